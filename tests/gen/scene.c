#include "scene.h"

#include <math.h>
#include <stdlib.h>
#include <string.h>

/* The scenes use only +, -, *, / and sqrt on doubles, which IEEE 754 rounds
   exactly, so the vectors do not depend on the C library. */

/* HASHING */

static uint64_t mix(uint64_t x)
{
    x += 0x9E3779B97F4A7C15ull;
    x = (x ^ (x >> 30)) * 0xBF58476D1CE4E5B9ull;
    x = (x ^ (x >> 27)) * 0x94D049BB133111EBull;
    return x ^ (x >> 31);
}

static uint64_t hash4(uint64_t seed, int a, int b, int c, int d)
{
    uint64_t h = mix(seed);
    h = mix(h ^ (uint32_t)a);
    h = mix(h ^ ((uint64_t)(uint32_t)b << 20));
    h = mix(h ^ ((uint64_t)(uint32_t)c << 40));
    return mix(h ^ ((uint64_t)(uint32_t)d << 52));
}

static double uniform(uint64_t h)
{
    return (double)(h >> 11) / 9007199254740992.0;
}

/* Gaussian of unit variance from four uniforms (Irwin-Hall). */
static double gaussian(uint64_t seed, int a, int b, int c, int d)
{
    double sum = 0.0;
    int i;

    for (i = 0; i < 4; i++)
        sum += uniform(hash4(seed + 17 * (uint64_t)i, a, b, c, d));
    return (sum - 2.0) * 1.7320508075688772;
}

/* Smooth value noise in 0..1 with a lattice of cell x cell quads. */
static double value_noise(uint64_t seed, int x, int y, int cell_x, int cell_y)
{
    int ix = x / cell_x, iy = y / cell_y;
    double fx = (double)(x % cell_x) / cell_x;
    double fy = (double)(y % cell_y) / cell_y;
    double v00 = uniform(hash4(seed, ix, iy, 0, 0));
    double v10 = uniform(hash4(seed, ix + 1, iy, 0, 0));
    double v01 = uniform(hash4(seed, ix, iy + 1, 0, 0));
    double v11 = uniform(hash4(seed, ix + 1, iy + 1, 0, 0));
    double sx = fx * fx * (3.0 - 2.0 * fx);
    double sy = fy * fy * (3.0 - 2.0 * fy);
    double top = v00 + (v10 - v00) * sx;
    double bottom = v01 + (v11 - v01) * sx;
    return top + (bottom - top) * sy;
}

/* SCENE SET-UP */

void scene_init(struct scene *scene, enum scene_kind kind, int frame_width, int height, uint64_t seed, const struct hdrm_regs *regs)
{
    int b, c;

    memset(scene, 0, sizeof *scene);
    scene->kind = kind;
    scene->frame_width = frame_width;
    scene->height = height;
    scene->seed = seed;
    scene->exposure[HDRM_SHORT] = 4096.0 / regs->ratio_s;
    scene->exposure[HDRM_REF] = 1.0;
    scene->exposure[HDRM_LONG] = 4096.0 / regs->ratio_l;
    for (b = 0; b < 3; b++)
        for (c = 0; c < 4; c++)
            scene->black[b][c] = regs->black[b][c];
    scene->read_noise = 2.0;
    scene->shot_gain = 0.4;
}

void scene_add_object(struct scene *scene, int x, int y, int width, int height, double radiance, int moved_bracket, int dx, int dy)
{
    struct scene_object *object;
    int b;

    if (scene->object_count == SCENE_MAX_OBJECTS)
        abort();
    object = &scene->objects[scene->object_count++];
    for (b = 0; b < 3; b++) {
        object->x[b] = x + (b == moved_bracket ? dx : 0);
        object->y[b] = y + (b == moved_bracket ? dy : 0);
    }
    object->width = width;
    object->height = height;
    object->radiance = radiance;
}

int scene_in_object(const struct scene_object *object, int bracket, int x, int y)
{
    return x >= object->x[bracket] && x < object->x[bracket] + object->width &&
           y >= object->y[bracket] && y < object->y[bracket] + object->height;
}

/* RADIANCE */

static const double channel_gain[4] = {0.85, 1.0, 1.0, 0.7};

/* Radiance in reference DN above black; *noisy is cleared where the scene
   must read exactly. */
static double radiance(const struct scene *scene, int bracket, int x, int y, int c, int *noisy)
{
    double width = scene->frame_width;
    double value;
    int i;

    *noisy = 1;
    for (i = 0; i < scene->object_count; i++)
        if (scene_in_object(&scene->objects[i], bracket, x, y))
            return scene->objects[i].radiance * channel_gain[c];

    switch (scene->kind) {
    case SCENE_NATURAL: {
        static const double bands[5] = {1.0, 0.55, 1.3, 0.8, 1.15};
        double illumination = 250.0 + 1000.0 * x / width + 8.0 * y;
        double reflectance = 0.45 + 0.25 * value_noise(scene->seed, x, y, 12, 6) + 0.08 * value_noise(scene->seed + 1, x, y, 3, 3);
        reflectance *= bands[(x / 24) % 5];
        if (3 * y > (x % 96) + 20)
            reflectance *= 0.75;
        value = 2.0 * illumination * reflectance;
        if (x >= 0.58 * width && x < 0.72 * width && y >= 3 && y < 13)
            value = 9000.0 + 4000.0 * value_noise(scene->seed + 2, x, y, 6, 4) + 150.0 * (y - 3);
        if (x >= 0.08 * width && x < 0.26 * width && y >= 16 && y < 30)
            value *= 0.05;
        break;
    }
    case SCENE_GHOSTS:
        if (y < scene->height / 2)
            value = 1500.0 * (0.9 + 0.2 * value_noise(scene->seed, x, y, 8, 4));
        else
            value = 250.0 * (0.9 + 0.2 * value_noise(scene->seed, x, y, 8, 4));
        break;
    case SCENE_RAMPS:
        /* rows 0-3 shadow ramp, 4-11 highlight ramp then flat 12,000, 12-15 full ramp */
        if (y < 4) {
            value = 4.0 * x;
        } else if (y < 12) {
            if (x >= 24) {
                *noisy = 0;
                return 12000.0;
            }
            value = 1000.0 + 11000.0 * x / 24.0;
        } else {
            double t = x / width;
            value = 16000.0 * t * t * t;
        }
        break;
    case SCENE_FLAT:
        *noisy = 0;
        return scene->flat_radiance;
    default:
        value = 0.0;
        break;
    }
    return value * channel_gain[c];
}

/* RAW QUADS */

void scene_quad(const struct scene *scene, int x, int y, struct hdrm_quad *quad)
{
    int b, c;

    memset(quad, 0, sizeof *quad);
    for (b = 0; b < 3; b++) {
        for (c = 0; c < 4; c++) {
            double signal, raw;
            int noisy, value;

            /* In the lower half most reference samples clip, so the short
               carries the output up to the top of its range. In the last
               quarter the long alternates between clipped and just below the
               clip in bands of 8 columns, so its weight changes between
               levels and the collapse overshoots the upper clamp. */
            if (scene->kind == SCENE_NOISE) {
                uint64_t h = hash4(scene->seed, x, y, c, b);
                int lower = y >= scene->height / 2;
                int last = y >= scene->height * 3 / 4;
                quad->raw[b][c] = (uint16_t)(h & 0xFFF);
                if (b == HDRM_REF && lower && (last || (h >> 12) % 4 != 0))
                    quad->raw[b][c] = 4095;
                if (b == HDRM_LONG && last)
                    quad->raw[b][c] = (uint16_t)(x % 16 < 8 ? 4095 : 3990 + (h >> 12) % 32);
                continue;
            }
            signal = scene->exposure[b] * radiance(scene, b, x, y, c, &noisy);
            raw = scene->black[b][c] + signal;
            if (noisy)
                raw += sqrt(scene->read_noise * scene->read_noise + scene->shot_gain * signal) * gaussian(scene->seed + 99, x, y, c, b);
            if (raw < 0.0)
                raw = 0.0;
            if (raw > 4095.0)
                raw = 4095.0;
            value = (int)(raw + 0.5);
            quad->raw[b][c] = (uint16_t)(value > 4095 ? 4095 : value);
        }
    }
}

/* One well-formed stripe cut from the frame at column x0. */
void scene_stripe(const struct scene *scene, int x0, int width, struct hdrm_stripe *stripe)
{
    int x, y;

    stripe->width = width;
    stripe->height = scene->height;
    stripe->sof = 1;
    stripe->errors = 0;
    stripe->quads = malloc((size_t)width * scene->height * sizeof *stripe->quads);
    if (!stripe->quads)
        abort();
    for (y = 0; y < scene->height; y++)
        for (x = 0; x < width; x++)
            scene_quad(scene, x0 + x, y, &stripe->quads[y * width + x]);
}

/* SETTINGS */

static void write_black(struct hdrm_regs *regs, const int black[3][4])
{
    int b, c;

    for (b = 0; b < 3; b++)
        for (c = 0; c < 4; c++)
            hdrm_regs_write(regs, HDRM_REG_BLACK + 4 * b + c, black[b][c]);
}

/* Short at 1/4 and long at 4x the reference exposure. */
void settings_phone(struct hdrm_regs *regs)
{
    static const int black[3][4] = {{64, 63, 65, 62}, {63, 64, 62, 65}, {65, 64, 63, 64}};

    hdrm_regs_clear(regs);
    write_black(regs, black);
    hdrm_regs_write(regs, HDRM_REG_RATIO_S, 0x4000);
    hdrm_regs_write(regs, HDRM_REG_RATIO_L, 0x0400);
    hdrm_regs_write(regs, HDRM_REG_CLIP_R, 4031);
    hdrm_regs_write(regs, HDRM_REG_CLIP_L, 4031);
    hdrm_regs_write(regs, HDRM_REG_OFFSET_S, 48);
    hdrm_regs_write(regs, HDRM_REG_OFFSET_L, 32);
    hdrm_regs_write(regs, HDRM_REG_SLOPE_S, 0x00A4);        /* 0.04 */
    hdrm_regs_write(regs, HDRM_REG_SLOPE_L, 0x0080);        /* 0.031 */
    hdrm_regs_write(regs, HDRM_REG_FALL_S, 2);
    hdrm_regs_write(regs, HDRM_REG_FALL_L, 2);
    hdrm_regs_write(regs, HDRM_REG_RAMP_LO_S, 128);
    hdrm_regs_write(regs, HDRM_REG_RAMP_SH_S, 3);
    hdrm_regs_write(regs, HDRM_REG_RAMP_HI_L, 960);
    hdrm_regs_write(regs, HDRM_REG_RAMP_SH_L, 2);
    hdrm_regs_write(regs, HDRM_REG_FILTER_K, 3);
}

/* Short at 1/2 and long at 2x, for the second stripe of the frames case. */
void settings_phone_b(struct hdrm_regs *regs)
{
    static const int black[3][4] = {{60, 61, 59, 62}, {61, 60, 62, 59}, {60, 60, 61, 61}};

    hdrm_regs_clear(regs);
    write_black(regs, black);
    hdrm_regs_write(regs, HDRM_REG_RATIO_S, 0x2000);
    hdrm_regs_write(regs, HDRM_REG_RATIO_L, 0x0800);
    hdrm_regs_write(regs, HDRM_REG_CLIP_R, 4000);
    hdrm_regs_write(regs, HDRM_REG_CLIP_L, 3990);
    hdrm_regs_write(regs, HDRM_REG_OFFSET_S, 40);
    hdrm_regs_write(regs, HDRM_REG_OFFSET_L, 40);
    hdrm_regs_write(regs, HDRM_REG_SLOPE_S, 0x0080);
    hdrm_regs_write(regs, HDRM_REG_SLOPE_L, 0x0080);
    hdrm_regs_write(regs, HDRM_REG_FALL_S, 3);
    hdrm_regs_write(regs, HDRM_REG_FALL_L, 3);
    hdrm_regs_write(regs, HDRM_REG_RAMP_LO_S, 64);
    hdrm_regs_write(regs, HDRM_REG_RAMP_SH_S, 3);
    hdrm_regs_write(regs, HDRM_REG_RAMP_HI_L, 1900);
    hdrm_regs_write(regs, HDRM_REG_RAMP_SH_L, 3);
    hdrm_regs_write(regs, HDRM_REG_FILTER_K, 2);
}

/* Extreme gains and a wide threshold, so that weights spread over 0..128. */
void settings_noise(struct hdrm_regs *regs)
{
    static const int black[3][4] = {{64, 63, 65, 62}, {63, 64, 62, 65}, {65, 64, 63, 64}};

    hdrm_regs_clear(regs);
    write_black(regs, black);
    hdrm_regs_write(regs, HDRM_REG_RATIO_S, 0xFFFF);
    hdrm_regs_write(regs, HDRM_REG_RATIO_L, 0xFFFF);
    hdrm_regs_write(regs, HDRM_REG_CLIP_R, 4031);
    hdrm_regs_write(regs, HDRM_REG_CLIP_L, 4031);
    hdrm_regs_write(regs, HDRM_REG_OFFSET_S, 24000);
    hdrm_regs_write(regs, HDRM_REG_OFFSET_L, 0xFFFF);
    hdrm_regs_write(regs, HDRM_REG_SLOPE_S, 0x4000);
    hdrm_regs_write(regs, HDRM_REG_SLOPE_L, 0);
    hdrm_regs_write(regs, HDRM_REG_FALL_S, 7);
    hdrm_regs_write(regs, HDRM_REG_FALL_L, 7);
    hdrm_regs_write(regs, HDRM_REG_RAMP_LO_S, 0);
    hdrm_regs_write(regs, HDRM_REG_RAMP_SH_S, 0);
    hdrm_regs_write(regs, HDRM_REG_RAMP_HI_L, 0xFFFF);
    hdrm_regs_write(regs, HDRM_REG_RAMP_SH_L, 4);
    hdrm_regs_write(regs, HDRM_REG_FILTER_K, 1);
}

/* SCENES */

/* Gradient, edges, texture, a window that clips the reference and the long,
   a deep shadow, a dark object moved in the short and a bright one moved in
   the long. */
void scene_natural(struct scene *scene, int frame_width, int height, uint64_t seed, const struct hdrm_regs *regs)
{
    int first = frame_width * 47 / 100;
    int second = frame_width * 16 / 100;

    scene_init(scene, SCENE_NATURAL, frame_width, height, seed, regs);
    scene_add_object(scene, first, 8, 3, 3, 30.0, HDRM_SHORT, 5, 1);
    scene_add_object(scene, second, 22, 3, 2, 900.0, HDRM_LONG, 6, 1);
    if (frame_width > 400) {
        scene_add_object(scene, frame_width * 80 / 100, 10, 4, 4, 20.0, HDRM_SHORT, -6, 0);
        scene_add_object(scene, frame_width * 35 / 100, 20, 2, 2, 3000.0, HDRM_SHORT, 3, 2);
    }
}

/* Bright upper half for the short's ghosts, dark lower half where the long is
   valid for its own. */
void scene_ghosts(struct scene *scene, int frame_width, int height, uint64_t seed, const struct hdrm_regs *regs)
{
    scene_init(scene, SCENE_GHOSTS, frame_width, height, seed, regs);
    scene_add_object(scene, 10, 6, 2, 2, 40.0, HDRM_SHORT, 4, 0);
    scene_add_object(scene, 30, 5, 4, 4, 40.0, HDRM_SHORT, 6, 1);
    scene_add_object(scene, 10, 21, 2, 2, 960.0, HDRM_LONG, 5, 0);
    scene_add_object(scene, 36, 20, 4, 4, 960.0, HDRM_LONG, 7, 1);
}
